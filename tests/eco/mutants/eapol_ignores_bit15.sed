s/descriptor.ethertype == ETHERTYPE_EAPOL/(descriptor.ethertype | 16'h8000) == (ETHERTYPE_EAPOL | 16'h8000)/
