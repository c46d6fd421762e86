# =============================================================================
# trial_hook.tcl - Trials of the power ECO in the place-and-route tool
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
