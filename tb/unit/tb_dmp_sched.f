../../rtl/dmp_icg.v
../../rtl/dmp_pilot_gen.v
../../rtl/dmp_desc_in.v
../../rtl/dmp_sched.v
../../rtl/dmp_top_regs.v
../models/ICGx2_ASAP7_75t_R.v
tb_dmp_sched.sv
