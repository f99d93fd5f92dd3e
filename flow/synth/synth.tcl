# Synthesis of one level: BLOCK=slice|tile OUT=build/<block>/synth yosys -c flow/synth/synth.tcl
yosys -import

set root [file normalize [file join [file dirname [info script]] ../..]]
set block $::env(BLOCK)
set out [file normalize $::env(OUT)]
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(TMPDIR) /tmp
file mkdir $out/lib

# SS libraries, LVT only (SLVT is left to timing repair in the flow)
set nldm $platform/lib/NLDM
set cell_libs {}
foreach name {
  asap7sc7p5t_AO_LVT_SS_nldm_211120
  asap7sc7p5t_INVBUF_LVT_SS_nldm_220122
  asap7sc7p5t_OA_LVT_SS_nldm_211120
  asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120
} {
  exec gzip -dc $nldm/$name.lib.gz > $out/lib/$name.lib
  lappend cell_libs $out/lib/$name.lib
}
set seq_lib $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
lappend cell_libs $seq_lib
set macro_libs [list $nldm/fakeram_256x128.lib $nldm/fakeram_256x64.lib $nldm/fakeregfile_128x64.lib]

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib $lib
}

# elaboration
set sources [lsort [glob $root/rtl/*.sv]]
if {$block eq "slice"} {
  set top sssp_slice
  set units {sssp_update sssp_bucket sssp_fetch sssp_slice_ring sssp_sram_256x128 sssp_sram_256x64 sssp_sram_128x64}
  read_slang --keep-hierarchy --top $top {*}$sources
} elseif {$block eq "tile"} {
  set top sssp_tile
  set units {}
  read_slang --keep-hierarchy --top $top --blackboxed-module sssp_slice {*}$sources
} else {
  error "BLOCK is slice or tile, not $block"
}
hierarchy -check -top $top
chformal -remove

# A register whose variable carries (* keep *) stays a flop of its own, never
# merged with an equal one: the per-slice reset and BIST enable copies are placed
# at their slices.
setattr -set keep 1 a:keep w:* %i %ci1:+\[Q\] t:\$*dff %i

# Slang gives every instance a module named type$path. The units keep their
# hierarchy under a plain name (type, or type_instance where the type repeats)
# and everything else is flattened into its parent.
set modules [split [string trim [tee -q -s result.string select -list-mod *]] "\n"]
foreach module $modules {
  lassign [split $module $] type path
  if {$type ni $units} continue
  set copies [llength [lsearch -all -glob $modules "$type\$*"]]
  set name $type
  if {$copies > 1} {
    set name ${type}_[string map {u_ ""} [lindex [split $path .] end]]
  }
  yosys rename $module $name
  chtype -set $name t:$module
  setattr -mod -set keep_hierarchy 1 $name
}

# generic synthesis, Kogge-Stone carry chains
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Registers are named after their RTL variable (bist_enable_q_reg), which the
# constraints, the scan scripts and equivalence checking rely on.
yosys rename -wire -suffix _reg t:*DFF*
opt_clean -purge

# Flops: resets and enables become logic, so every flop is a DFFHQN with an SDFH
# twin. DFFHQx4 (Q output) has none. The asynchronous flops of the synchronizers
# map to DFFASRHQNx1 and stay out of the chains.
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01
dfflibmap -liberty $seq_lib -dont_use DFFHQx4* -dont_use DFFHQNx3* -dont_use DFFL* -dont_use SDF* -dont_use ICG*
opt -purge
setundef -zero

# combinational mapping against the 1111 ps cycle
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
set abc_libs {}
foreach lib $cell_libs {
  lappend abc_libs -liberty $lib
}
abc -D 1111 -constr $out/abc.constr {*}$abc_libs -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFF* -dont_use DLL* -dont_use DHL*
opt_clean -purge

# ties, buffers for feedthroughs, clean bit-level nets
splitnets
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -mapped

# The hardened slice is instantiated by its Liberty view, which takes no parameters.
if {$block eq "tile"} {
  set dump [tee -q -s result.string dump t:sssp_slice]
  foreach {match name} [regexp -all -inline {parameter \\(\w+)} $dump] {
    setparam -unset $name t:sssp_slice
  }
}

set stat_libs {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -o $out/stat.txt stat {*}$stat_libs -top $top
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
