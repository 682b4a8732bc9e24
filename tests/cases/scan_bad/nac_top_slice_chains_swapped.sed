# each slice's chains 3 and 2, of the same length and polarity, trade their scan inputs at the top; the
# instance's scan_in list starts with bit 3 and goes on with bit 2 on the next line
/^    \.scan_in({[^,]*,$/{
  N
  s/^\(    \.scan_in({\)\([^,]*\),\n    \([^,]*\),$/\1\3,\n    \2,/
}
