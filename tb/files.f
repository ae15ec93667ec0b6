model/dsb_ref_pkg.sv
tb/dsb_bench_pkg.sv
tb/dsb_tb.sv
