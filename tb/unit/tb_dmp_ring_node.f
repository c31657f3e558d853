// ============================================================================
// tb_dmp_ring_node.f
// Sources of the ring node bench
// ============================================================================
../../rtl/dmp_sync_bit.v
../../rtl/dmp_sync_reset.v
../../rtl/dmp_icg.v
../../rtl/dmp_ring_node.v
../models/ICGx2_ASAP7_75t_R.v
tb_dmp_ring_node.sv
