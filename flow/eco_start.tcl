# Walpolar-DFE ECO start layout

source flow/settings.tcl
set stage eco_start
set dir $build_dir/$stage
file mkdir $dir

# Read the kit and the start DEF, which make has checked against its recorded sha256
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $dir/$design.def
puts "eco start: [llength [[ord::get_db_block] getInsts]] cells from $dir/$design.def"

# Save it as the stage's database
write_db $dir/$design.odb
