tb/models/fakeram_256x64.sv
tb/models/fakeram7_2048x39.sv
tests/scan/scan_shift_tb.sv
