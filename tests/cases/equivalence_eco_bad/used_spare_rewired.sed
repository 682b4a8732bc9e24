# the list swaps the nets of the OAI22's A1 and B1 pins, which the netlist has the other way round
/^spare_06_oai22\t/s/A1=_02147_ \(.*\)B1=_02163_/A1=_02163_ \1B1=_02147_/
