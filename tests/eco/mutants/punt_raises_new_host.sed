s/^\( *\)action = ACTION_PUNT;/&\n\1raise_new_host = !policy_hit;/
