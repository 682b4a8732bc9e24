s/== ETHERTYPE_EAPOL || descriptor.ethertype == ETHERTYPE_LLDP/== ETHERTYPE_EAPOL \&\& descriptor.ethertype == ETHERTYPE_LLDP/
