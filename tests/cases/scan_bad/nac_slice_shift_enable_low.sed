# one scan flop's scan enable is tied low, so it loads its functional data while the others shift
0,/^    \.SE([^t][^)]*)/s//    .SE(1'b0)/
