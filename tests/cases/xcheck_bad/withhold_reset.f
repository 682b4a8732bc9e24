+define+XCHECK_WITHHOLD_RESET
