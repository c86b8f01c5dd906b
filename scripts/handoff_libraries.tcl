# Hand-off Liberty files

# List the kit's views of every flavour at one corner, and the register files
# The kit holds a second SIMPLE RVT view at FF, so every file is named by the
# release that the platform reads. The register files have only a typical
# view, which every corner reads.
proc handoff_libraries {corner} {
  set directory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach flavor {L R SL} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set found [glob -nocomplain $directory/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_${release}.lib*]
      if {[llength $found] != 1} {
        error "expected one $group ${flavor}VT $corner library, found [llength $found]"
      }
      lappend files [lindex $found 0]
    }
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
    set file $directory/$macro.lib
    if {![file readable $file]} {
      error "cannot read $file"
    }
    lappend files $file
  }
  return $files
}
