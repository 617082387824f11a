# Picture of the chip from a DEF

set_thread_count $::env(FLOW_THREADS)

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
foreach kind {1024x32 256x48 256x32 512x32} {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${kind}_c2_bm_bist.lef
}
read_def $::env(FLOW_DEF)

save_image -width 600 $::env(FLOW_IMAGE)
