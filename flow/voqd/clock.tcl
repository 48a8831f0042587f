# Top level clock tree settings

set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set clock_cluster_size 20
set clock_cluster_diameter 30

# Reach and sequence tables join the register tree after it is built. The
# partitions stay on the tree, which balances each clk pin against the
# registers with the insertion delay of the partition's timing model.
set clock_held_masters $table_masters
set clock_sram_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
