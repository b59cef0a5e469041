tb/spray_model.sv
tb/spray_traffic.sv
tb/spray_tb.sv
