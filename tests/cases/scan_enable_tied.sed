/^ SDF/{
  :flop
  /;$/!{
    N
    b flop
  }
  s/\.SE([^)]*)/.SE(1'b0)/
  :rest
  n
  b rest
}
