s/descriptor.ethertype == ETHERTYPE_LLDP/(descriptor.ethertype | 16'h0400) == (ETHERTYPE_LLDP | 16'h0400)/
