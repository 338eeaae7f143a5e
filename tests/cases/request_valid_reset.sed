# the request register's reset value inverted: rreq_valid high in reset
s/^      rreq_valid <= 1'b0;$/      rreq_valid <= 1'b1;/
