# slice 0's chains 2 and 3, of the same length and polarity, trade their scan inputs at the top
s/^    \.scan_in({scan_in\[3\],$/    .scan_in({scan_in[2],/
t
s/^    scan_in\[2\],$/    scan_in[3],/
