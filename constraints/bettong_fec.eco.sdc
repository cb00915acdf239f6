# Bettong-FEC ECO revision additions

# Hold uncertainty
# The reliability review raises hold uncertainty from 5 to 10 ps on every
# clock at both corners. Setup uncertainty stays as the base file sets it.
set_clock_uncertainty -hold 10 [all_clocks]

# Transition
set_max_transition 90 [current_design]
