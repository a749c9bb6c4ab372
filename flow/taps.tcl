source $::env(FLOW_DIR)/load.tcl
read_db $build_dir/3_macros.odb

lassign $macro_halo halo_x halo_y
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -distance $tap_distance -halo_width_x $halo_x -halo_width_y $halo_y

write_db $build_dir/4_taps.odb
