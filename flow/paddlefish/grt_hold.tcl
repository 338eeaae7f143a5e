# the global router's estimate puts the top's clock tree up to 50 ps later at FF than it comes out of routing, so hold
# repair here spent its whole allowance, half of the top's hold buffers, on slack that routing gives back: hold is
# repaired once the tree is built and by the ECO after routing, and the setup repair here keeps the hold buffers
set ::env(HOLD_SLACK_MARGIN) -1000
set ::env(SKIP_BUFFER_REMOVAL) 1
