tb/tb_pkg.sv
tb/miss_unit_model.sv
tb/ref_model.sv
tb/throughput_meter.sv
tb/core_agent.sv
tb/tb_env_pkg.sv
tb/ahb_master_model.sv
tb/bench_tests.sv
tb/ahb_master.sv
tb/bench_control.sv
tb/tywyn_tb.sv
