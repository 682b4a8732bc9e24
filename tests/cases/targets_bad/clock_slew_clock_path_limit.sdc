# a transition limit on every clock path, which the flat check must measure
set_max_transition 60 -clock_path [all_clocks]
