s/assign test_enable = scan_en | test_mode;/assign test_enable = 1'b0;/
