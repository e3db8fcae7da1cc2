// Top testbench with the power-virus monitor

module fpi_top_virus_harness;

  fpi_top_tb fpi_top_tb ();

  fpi_top_virus_monitor u_monitor ();

endmodule
