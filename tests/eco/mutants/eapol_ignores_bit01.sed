s/descriptor.ethertype == ETHERTYPE_EAPOL/(descriptor.ethertype | 16'h0002) == (ETHERTYPE_EAPOL | 16'h0002)/
