# A load on a port that the tile does not have
$a\
set_load 10 [get_ports {in_parity}]
