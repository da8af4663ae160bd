# the coupling screen's SRAM address net: the u_ram1 branch of _07294_ moves behind the
# group 45 spare buffer, 1.4 um from the net's driver, and the branch to u_ram0's repeater
# chain stays on _07294_
connect spare_45_buf_0 A _07294_
connect spare_45_buf_0 Y eco_u_ram1_addr_7
connect u_tile_buffer.u_ram1.u_macro addr_in[7] eco_u_ram1_addr_7
