# Walpolar-DFE narrow mode

set timing_mode narrow
set constraints_dir [file dirname [info script]]

# Clocks and environment
source $constraints_dir/clocks.sdc
source $constraints_dir/environment.sdc

# Port budgets
source /opt/signoff/sdc.tcl
source $constraints_dir/rf.sdc
source $constraints_dir/link.sdc
source $constraints_dir/ahb.sdc
source $constraints_dir/passthru.sdc
source $constraints_dir/test.sdc

# Exceptions
source $constraints_dir/resets.sdc
source $constraints_dir/crossings.sdc
