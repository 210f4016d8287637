# Velourite-LLX design loading

source flow/config.tcl

# Read the technology, cells and macros
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

# Read the slow corner
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

proc load_stage {name} {
  puts "load: $::build_dir/$name.odb"
  read_db $::build_dir/$name.odb
  read_sdc $::func_sdc
  source $::platform_dir/setRC.tcl
}

proc save_stage {name} {
  puts "save: $::build_dir/$name.odb and .def"
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}
