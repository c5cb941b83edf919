s/\.enable      (read_gate_enable\[copy\] & bank_run),/.enable      (read_gate_enable[1 - copy] \& bank_run),/
