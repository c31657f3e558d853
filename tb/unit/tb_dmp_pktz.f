../../rtl/dmp_icg.v
../../rtl/dmp_pktz.v
../models/ICGx2_ASAP7_75t_R.v
tb_dmp_pktz.sv
