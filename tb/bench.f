tb/corona_sag_tb_pkg.sv
tb/corona_sag_tb.sv
