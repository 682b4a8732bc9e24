# one flop of the lookup loses the name that synthesis gave it
s/ \\u_lookup\.policy_hit\(\$_[A-Z0-9_]*_\) / \\u_lookup.policy_hit_moved\1 /
