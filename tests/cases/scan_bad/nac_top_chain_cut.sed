# the top's first scan input on a line of its own that is not a spare flop's tie is tied high, which cuts its
# chain in two; spare flops come first in the netlist, with their scan inputs on their tie nets
0,/^    \.SI([^s][^)]*)/s//    .SI(1'b1)/
