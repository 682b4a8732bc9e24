# the top's first scan input on a line of its own is tied high, which cuts its chain in two
0,/^    \.SI([^)]*)/s//    .SI(1'b1)/
