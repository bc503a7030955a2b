# Clock tree settings

set ::flow(clock_root_buffer) sg13g2_buf_16
set ::flow(clock_buffers) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::flow(clock_cluster_size) 8
set ::flow(clock_cluster_diameter) 60
set ::flow(clock_buffer_distance) 100
set ::flow(sram_cluster_diameter) 100
set ::flow(sram_clock_buffer) sg13g2_buf_8
set ::flow(sram_clock_lead) 0.3
set ::flow(sram_lead_margin) 0.1
