# =============================================================================
# synth.tcl
# Yosys synthesis of one level to ASAP7 cells
# =============================================================================

yosys -import

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/common/kit.tcl
source flow/$level/setup.tcl

# -----------------------------------------------------------------------------
# Libraries and black boxes
# -----------------------------------------------------------------------------
set liberty_files [kit_liberty SS $synth_vts]
foreach file $liberty_files {
  read_liberty -lib -overwrite $file
}
foreach file $black_box_liberty {
  read_liberty -lib -overwrite $file
}

set dont_use {}
foreach pattern [kit_dont_use] {
  lappend dont_use -dont_use $pattern
}

# -----------------------------------------------------------------------------
# Elaboration
# -----------------------------------------------------------------------------
set slang_args [list -D SYNTHESIS --top $design --ignore-assertions]
foreach module $black_boxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $design

# A hardened block is built with its default parameters, and a netlist
# reader takes no parameters on a macro instance.
foreach module $black_boxes {
  foreach parameter $black_box_parameters {
    setparam -unset $parameter t:$module
  }
}

# -----------------------------------------------------------------------------
# Register copies
# -----------------------------------------------------------------------------
# Registers that the RTL marks (* keep *) are copies for separate places,
# such as one reset or ready copy per tile. Mapped to single-bit cells and
# kept here, because width reduction and cell merging would fold them into
# one flip-flop. The keep then moves from the wires to the registers alone:
# a kept wire must have a driver, and where only the complement of a copy is
# used, the inverter that drove the kept true output had no load.
select -set copies a:keep w:* %i %ci1 t:\$*dff* %i
simplemap @copies
select -set copies a:keep w:* %i %ci1 t:\$_*DFF* %i
setattr -set keep 1 @copies
setattr -unset keep @copies %co1 w:* %i
select -clear

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------
# Carry chains go to a Kogge-Stone prefix network, and ABC sees the adders
# as plain logic, because the kit's full-adder cells are slow at SS.
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print

# Register cells take the name of the wire that they drive.
yosys rename -wire -suffix _reg
opt -purge

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------
set flop_vt [lindex $synth_vts 0]
dfflibmap -liberty [kit_sequential_liberty SS $flop_vt] {*}$dont_use
opt
setundef -zero

# Delay-driven mapping with buffering and sizing at the SS corner. The
# classic mapper gave shorter paths here than the &nf script.
set abc_script [join {
  strash dch map\ {D} topo buffer\ -c upsize\ {D} dnsize\ {D}
} {;}]
set abc_liberty {}
foreach file $liberty_files {
  lappend abc_liberty -liberty $file
}
abc {*}$abc_liberty {*}$dont_use -D $abc_delay -script +$abc_script
opt_clean -purge

splitnets
opt_clean -purge
hilomap -singleton -hicell [kit_cell TIEHIx1 $flop_vt] H -locell [kit_cell TIELOx1 $flop_vt] L
insbuf -buf [kit_cell BUFx2 $flop_vt] A Y

# -----------------------------------------------------------------------------
# Reports and netlist
# -----------------------------------------------------------------------------
tee -o $build_dir/synth_check.rpt check -mapped -assert
tee -o $build_dir/synth_cells.rpt stat -top $design {*}$abc_liberty
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
