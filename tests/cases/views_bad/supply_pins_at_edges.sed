# the top's abstract with every supply pin that pdngen made, the rail and strap ends at the die edge among them
s/^  if {\[info exists ::env(SUPPLY_PIN_LAYER)\]} {$/  if {0} {/
