# registers whose next state the change alters, by level
nac_slice u_lookup.read_eapol
nac_top
