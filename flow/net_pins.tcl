# Net pins for the ECO stages

# List a net's pins as cell/pin and port names, sorted, so that two lists
# taken before and after a change compare equal when its pins are the same
proc rtm_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
