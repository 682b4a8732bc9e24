# the slice's signal layers reach M6, above the slice's limit of M5
set signal_layers M2-M6
