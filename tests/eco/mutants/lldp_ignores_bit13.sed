s/descriptor.ethertype == ETHERTYPE_LLDP/(descriptor.ethertype | 16'h2000) == (ETHERTYPE_LLDP | 16'h2000)/
