
# slice 3 with a slow clock tree and far slower logic than signed off
set_timing_derate -late -clock 2.0 [get_cells g_slice_3_u_slice/*]
set_timing_derate -late -data 4.0 [get_cells g_slice_3_u_slice/*]
