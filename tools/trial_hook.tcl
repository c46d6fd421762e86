# =============================================================================
# trial_hook.tcl - Power ECO steps that the place-and-route tool provides
# =============================================================================

# A trial keeps or takes back every edit since it opened, with the wiring and
# parasitics of the edited nets
proc eco_trial_open { } {
  begin_trial
}

proc eco_trial_keep { } {
  end_trial -keep
}

proc eco_trial_undo { } {
  end_trial -undo
}

# The detailed router cures antennas with metal alone, and places no
# repeater
proc eco_route_options { } {
  return {-bridge_antennas}
}

# Antennas that neither bridges nor the ECO's taken-back changes cure get
# diodes alone, no repeater or load gate
proc eco_diode_repair { cell } {
  repair_antennas $cell -diode_only
}
