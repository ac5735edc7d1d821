rtl/wsb_pkg.sv
rtl/macros/fakeram_32x46.sv
rtl/macros/fakeram_256x64.sv
rtl/macros/fakeram7_128x64.sv
rtl/macros/fakeram7_256x32.sv
rtl/macros/fakeram7_64x28.sv
sim/ICGx1_ASAP7_75t_R.sv
-y rtl/common
-y rtl/slice
-y rtl/top
+libext+.sv
