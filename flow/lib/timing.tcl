# Timing modes and corners

# One scene for each mode and corner, named MODE_CORNER, from {mode sdc ...} and {corner libraries ...};
# commands then act on the first mode
proc define_scenes {modes corners} {
  foreach {mode sdc} $modes {
    read_sdc -mode $mode $sdc
  }
  foreach {corner libraries} $corners {
    foreach {mode sdc} $modes {
      define_scene ${mode}_$corner -mode $mode -liberty $libraries
    }
  }
  set_mode [lindex $modes 0]
}

# The kit's Liberty files of one corner for every threshold voltage, the same set as the build's
proc kit_liberty {corner} {
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    lappend files $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# Reads one corner's cell libraries and returns the names of its libraries, the memories' included
proc read_corner {corner memories} {
  set known [lmap lib [get_libs *] {get_name $lib}]
  foreach file [kit_liberty $corner] {
    read_liberty $file
  }
  set found {}
  foreach lib [get_libs *] {
    if {[get_name $lib] ni $known} {
      lappend found [get_name $lib]
    }
  }
  concat $found $memories
}
