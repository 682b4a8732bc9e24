s/descriptor.ethertype == ETHERTYPE_LLDP/(descriptor.ethertype | 16'h0008) == (ETHERTYPE_LLDP | 16'h0008)/
