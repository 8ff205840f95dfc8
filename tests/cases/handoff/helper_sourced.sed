# The sign-off helper and a variable, which a plain file must not need
$a\
source /opt/signoff/sdc.tcl\
set outside [at_mean_arrival clk]
