# Hand-off slack against sign-off

package require json

if {$argc != 2} {
  puts stderr "usage: tclsh scripts/handoff_compare.tcl FIGURES.txt REPORT.json"
  exit 2
}
lassign $argv figures_file report_file

# The views hold the netlist and parasitics that sign-off reads, and its
# constraints resolved, so the two timers should agree to within rounding.
# The tolerance of 2 ps covers the reference pin of each port budget, which
# the views choose once for every corner and sign-off at each corner.
set tolerance 2.0
set modes {func shift}
set corners {SS TT FF}
set checks {setup hold}
set failures 0

proc miss {message} {
  global failures
  puts "handoff_compare: FAIL $message"
  incr failures
}

# Read the plain STA figures
if {[catch {open $figures_file} handle]} {
  puts "handoff_compare: cannot read $figures_file"
  puts "FAIL handoff_compare: no plain STA figures"
  exit 1
}
set plain {}
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\w+) (\w+) (setup|hold) (-?[0-9]+(?:\.[0-9]+)?)$} $line -> mode corner check slack]} {
    miss "unparsed line in $figures_file: $line"
    continue
  }
  dict set plain $mode $corner $check $slack
}
close $handle

# Read sign-off's figures, both the summary and each check's own
if {[catch {open $report_file} handle]} {
  puts "handoff_compare: cannot read $report_file"
  puts "FAIL handoff_compare: no sign-off report"
  exit 1
}
if {[catch {::json::json2dict [read $handle]} report]} {
  puts "handoff_compare: $report_file is not JSON: $report"
  puts "FAIL handoff_compare: unreadable sign-off report"
  exit 1
}
close $handle
set signoff {}
if {[dict exists $report figures]} {
  dict for {name value} [dict get $report figures] {
    dict set signoff $name $value
  }
}
if {[dict exists $report checks]} {
  dict for {check body} [dict get $report checks] {
    if {![dict exists $body figures]} {
      continue
    }
    dict for {name figure} [dict get $body figures] {
      if {[dict exists $figure value]} {
        dict set signoff $name [dict get $figure value]
      }
    }
  }
}
puts "handoff_compare: [dict size $signoff] sign-off figures in $report_file, tolerance $tolerance ps"

# Compare every mode, corner and check
puts [format "%-6s %-6s %-6s %10s %10s %10s" mode corner check sta signoff difference]
foreach mode $modes {
  foreach corner $corners {
    foreach check $checks {
      set key ${check}_slack_${mode}_${corner}_ns
      if {![dict exists $plain $mode $corner $check]} {
        miss "$mode $corner $check: no plain STA figure"
        continue
      }
      set ours [dict get $plain $mode $corner $check]
      if {![dict exists $signoff $key]} {
        miss "$mode $corner $check: sign-off has no figure $key"
        continue
      }
      set theirs [dict get $signoff $key]
      if {![string is double -strict $theirs]} {
        miss "$mode $corner $check: sign-off's $key is '$theirs', not a number"
        continue
      }
      set theirs [expr {1000.0 * $theirs}]
      set difference [expr {round(100.0 * ($ours - $theirs)) / 100.0}]
      puts [format "%-6s %-6s %-6s %10.2f %10.2f %+10.2f" $mode $corner $check $ours $theirs $difference]
      if {abs($difference) > $tolerance} {
        miss [format "%s %s %s: %.2f ps in sta against %.2f ps at sign-off, %.2f ps apart" \
          $mode $corner $check $ours $theirs [expr {abs($difference)}]]
      }
    }
  }
}

if {$failures} {
  puts "FAIL handoff_compare: $failures figures missing, unparsed or apart by more than $tolerance ps"
  exit 1
}
puts "PASS handoff_compare: every mode and corner within $tolerance ps of sign-off"
