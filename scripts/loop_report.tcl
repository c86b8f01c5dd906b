# Slack of the plan's single-cycle loops
# openroad -exit scripts/loop_report.tcl with RTM_DB and RTM_SDC set

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the slow corner's views
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach view [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_*.lib*] {
      read_liberty $view
    }
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_*.lib]
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
  read_liberty $lib_dir/$macro.lib
}

# Load the design and estimate its wires
read_db $::env(RTM_DB)
read_sdc $::env(RTM_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Report the worst endpoint of each loop
set loops {
  "encoder parity feedback"          u_rs_encoder.parity*
  "solver iteration"                 u_decoder.u_key_equation.*cell_group*_held*
  "syndrome accumulators"            u_decoder.u_syndromes.accumulator*
  "fill decision to elastic write"   u_fill_word.write_valid*
}
set failures 0
foreach {name pattern} $loops {
  set registers [get_cells -quiet $pattern]
  if {[llength $registers] == 0} {
    puts "loop: $name matches no register ($pattern)"
    incr failures
    continue
  }
  set path [lindex [find_timing_paths -to $registers -path_delay max -sort_by_slack] 0]
  if {[llength $path] == 0} {
    puts "loop: $name has no timed path"
    incr failures
    continue
  }
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts [format "loop: %-32s %4d registers  worst slack %7.1f ps at %s" $name [llength $registers] $slack $endpoint]
}
if {$failures > 0} {
  error "loop_report: $failures loops not reported"
}
