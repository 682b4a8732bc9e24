s/descriptor.ethertype == ETHERTYPE_EAPOL/(descriptor.ethertype | 16'h0040) == (ETHERTYPE_EAPOL | 16'h0040)/
