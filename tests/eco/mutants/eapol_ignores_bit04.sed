s/descriptor.ethertype == ETHERTYPE_EAPOL/(descriptor.ethertype | 16'h0010) == (ETHERTYPE_EAPOL | 16'h0010)/
