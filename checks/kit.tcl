# Kit views for the checks

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64}

# Stop with a message when a check cannot go on
proc check_abort {message} {
  puts "FAIL: $message"
  exit 2
}

# Take an input from the environment
proc check_input {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    check_abort "$name is not set"
  }
  return $default
}

# Require a readable file
proc check_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    check_abort "cannot read $path"
  }
  return $path
}

# Read the technology, both cell flavors and the macros
proc read_kit_lefs {} {
  read_lef [check_file $::platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach flavor {L SL} {
    read_lef [check_file $::platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef]
  }
  foreach macro $::macro_masters {
    read_lef [check_file $::platform_dir/lef/$macro.lef]
  }
}

# Read the Liberty of one corner
# The macros have a typical view only, which serves at both corners.
proc read_kit_liberty {corner} {
  switch -- $corner {
    ss { set tag SS }
    tt { set tag TT }
    ff { set tag FF }
    default { check_abort "unknown corner $corner" }
  }
  foreach vt {LVT SLVT} {
    read_liberty [check_file $::lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
    read_liberty [check_file $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz]
    read_liberty [check_file $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz]
    read_liberty [check_file $::lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz]
    read_liberty [check_file $::lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz]
  }
  foreach macro $::macro_masters {
    read_liberty [check_file $::lib_dir/$macro.lib]
  }
}
