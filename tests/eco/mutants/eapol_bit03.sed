s/ETHERTYPE_EAPOL = 16'h888E;/ETHERTYPE_EAPOL = 16'h8886;/
