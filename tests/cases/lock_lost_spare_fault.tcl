# Spare connected outside the lock_lost edits, for the floorplan check
# RTM_DB=lock_lost.odb RTM_FAULT=CASE RTM_FAULT_DB=fault.odb openroad -exit tests/cases/lock_lost_spare_fault.tcl
# then scripts/check_floorplan --edits eco/lock_lost.tcl fault.odb must fail with
#   unused: "spares: gate spare_45_b_nand2_1 has A on eco_held_lock_lost"
#           and "edits: net eco_held_lock_lost has spare_45_b_nand2_1/A"
#   used:   "spares: used cell spare_45_b_oa21_0 has A2 on net9358"
#   enable: "spares: used flop spare_45_b_flop_ring_clk_2 has SE on"
#   load:   with --base, "edits: ... moved from _042432_ to _042412_, which the edits do not name"

read_db $::env(RTM_DB)
set block [ord::get_db_block]

proc find_pin {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the database"
  }
  return [$inst findITerm $pin]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the database, so the block does not hold the lock_lost edits"
  }
  return $net
}

# Move a spare pin off its tie net
# The spare gates and the tie nets are dont_touch, so release both for the
# move and hold them again.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set inst_held [$inst isDoNotTouch]
  set old_held [$old isDoNotTouch]
  $inst setDoNotTouch 0
  $old setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $old setDoNotTouch $old_held
  $inst setDoNotTouch $inst_held
  puts "fault: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [$old getName] to [$net getName]"
}

switch $::env(RTM_FAULT) {
  unused {
    # A spare that the edits leave free joins a net of the change
    move_pin [find_pin spare_45_b_nand2_1 A] [find_net eco_held_lock_lost]
  }
  used {
    # The ring-side clear's OA21 takes A2 off the tie net that makes it an AND2
    move_pin [find_pin spare_45_b_oa21_0 A2] [find_net net9358]
  }
  enable {
    # The ring-side flop's scan enable goes to the scan enable port
    set port [$block findBTerm scan_en]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "scan_en is missing or unconnected"
    }
    move_pin [find_pin spare_45_b_flop_ring_clk_2 SE] [$port getNet]
  }
  load {
    # A cell of the base moves from one existing net to another, which
    # leaves every spare as the edits leave it
    set moved 0
    foreach iterm [[find_net _042432_] getITerms] {
      if {[$iterm isInputSignal] && ![string match spare_* [[$iterm getInst] getName]]} {
        move_pin $iterm [find_net _042412_]
        set moved 1
        break
      }
    }
    if {!$moved} {
      error "no load of a base cell on _042432_"
    }
  }
  default {
    error "unknown RTM_FAULT $::env(RTM_FAULT)"
  }
}
write_db $::env(RTM_FAULT_DB)
