# every clock gate loses its test enable, so a gated flop shifts only while its functional enable is high
/^ ICGx[0-9]/,/;$/s/\.SE([^)]*)/.SE(1'b0)/
