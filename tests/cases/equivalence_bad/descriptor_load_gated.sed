# bit 95 of the lookup's descriptor loads only while desc_valid is high, where the RTL loads it every cycle;
# the bit is read only after a valid descriptor, so the ports never show it, but its next state differs
/^ [A-Za-z0-9_]* \\u_lookup\.descriptor\[95\]\$_[A-Z0-9_]*_ /i\
 wire descriptor_gated;\
 AND2x2_ASAP7_75t_R descriptor_gate (.A(desc_data[95]), .B(desc_valid), .Y(descriptor_gated));
/^ [A-Za-z0-9_]* \\u_lookup\.descriptor\[95\]\$_[A-Z0-9_]*_ /,/;/s/\.D([^)]*)/.D(descriptor_gated)/
