s/ETHERTYPE_LLDP = 16'h88CC;/ETHERTYPE_LLDP = 16'h88C8;/
