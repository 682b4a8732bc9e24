s/descriptor.ethertype == ETHERTYPE_EAPOL/(descriptor.ethertype | 16'h2000) == (ETHERTYPE_EAPOL | 16'h2000)/
