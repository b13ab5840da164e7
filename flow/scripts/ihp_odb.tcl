# IHP reference database from the synthesized netlist, without floorplan or placement; environment: TOP, NETLIST, DB

set ihp $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Technology, cells and SRAMs
read_lef $ihp/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $ihp/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_lef $ihp/sg13g2_sram/lef/$macro.lef
}

# Netlist
read_verilog $::env(NETLIST)
link_design $::env(TOP)

set block [ord::get_db_block]
puts "ihp_odb: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
write_db $::env(DB)
