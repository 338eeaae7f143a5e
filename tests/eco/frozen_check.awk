/^ERROR at .*result or data differs/ {
  block = 1
  printed++
  next
}
block == 1 {
  expected = $0
  sub(/^ *expected +/, "", expected)
  block = 2
  next
}
block == 2 {
  seen = $0
  sub(/^ *seen +/, "", seen)
  block = 3
  next
}
block == 3 {
  data = $NF
  block = 4
  next
}
block == 4 {
  block = 0
  if (sub(/^exception 12 /, "", expected) && sub(/^exception 8 /, "", seen) && expected == seen && data == $NF) {
    twelve++
  } else {
    other++
  }
  next
}
/^ERROR/ && !/^ERROR further/ {
  other++
}
/^exceptions seen 0\.\.12:/ {
  coded = $NF
}
/^BENCH FAIL/ {
  errors = $3
}
END {
  printf "%s: %d errors, %d code-12 beats expected, %d of %d printed mismatches are 12 seen as 8, %d other errors\n",
    FILENAME, errors, coded, twelve, printed, other
  exit !(errors > 0 && errors == coded && twelve == printed && other == 0)
}
