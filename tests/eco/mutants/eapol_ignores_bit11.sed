s/descriptor.ethertype == ETHERTYPE_EAPOL/(descriptor.ethertype | 16'h0800) == (ETHERTYPE_EAPOL | 16'h0800)/
