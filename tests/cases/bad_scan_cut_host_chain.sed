# Cut the clk_host chain at one flip-flop by tying its scan data input low
/^ sg13g2_sdfrbpq_[0-9]* \\u_host_if\.pin_wdata\[25\]\$_DFF_P_ /,/;/s/\.SCD([^)]*)/.SCD(1'b0)/
