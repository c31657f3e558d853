// ============================================================================
// tb_dmp_egress_fifo.f
// Sources of the egress FIFO bench
// ============================================================================
../../rtl/dmp_sync_bit.v
../../rtl/dmp_sync_reset.v
../../rtl/dmp_icg.v
../../rtl/dmp_egress_fifo.v
../models/ICGx2_ASAP7_75t_R.v
tb_dmp_egress_fifo.sv
