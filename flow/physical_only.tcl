# Masters without a signal pin (taps, fill, decap), which have neither Liberty nor a simulation
# model, so netlists for other tools leave them out
proc physical_only_masters {} {
  set masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
        }
      }
      if {!$signal} {
        lappend masters [$master getName]
      }
    }
  }
  return $masters
}
