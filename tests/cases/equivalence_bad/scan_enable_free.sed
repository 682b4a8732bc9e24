# the first scan flop takes its enable from a free scan input, so it can load its chain neighbour
0,/^    \.SE([^t][^)]*)/s//    .SE(scan_in[0])/
