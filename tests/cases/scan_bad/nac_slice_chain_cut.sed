# the first scan input on a line of its own is left open, which cuts its chain in two
0,/^    \.SI([^)]*)/s//    .SI()/
