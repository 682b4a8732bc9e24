s/descriptor.ethertype == ETHERTYPE_LLDP/(descriptor.ethertype | 16'h8000) == (ETHERTYPE_LLDP | 16'h8000)/
