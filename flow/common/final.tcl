# Final database, DEF and netlist of a routed level

source $::env(ROOT)/flow/common/platform.tcl
set out_dir $::env(OUT)

read_db $out_dir/5_3_eco.odb
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v
write_verilog -include_pwr_gnd $out_dir/6_final_pg.v
save_picture $out_dir/reports/6_final.png
