model/rx_model_pkg.sv
tb/tb_link_pkg.sv
tb/tb_scoreboard_pkg.sv
tb/tb_axi_master.sv
tb/tb_pasubio_rx.sv
