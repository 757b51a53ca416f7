rtl/tywyn_pkg.sv
rtl/clock_gate.sv
rtl/sram_tag.sv
rtl/sram_data.sv
rtl/bank_lock_buffer.sv
rtl/bank_tags.sv
rtl/bank_data.sv
rtl/bank_line_buffer.sv
rtl/bank_miss.sv
rtl/bank_pipe.sv
rtl/tywyn_bank.sv
tb/models/icg_cell.sv
tb/models/fakeram7_64x28.sv
tb/models/fakeram_256x128.sv
tb/unit/bank/bank_random_tb.sv
