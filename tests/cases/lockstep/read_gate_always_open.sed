s/\.enable      (read_gate_enable\[copy\] & bank_run),/.enable      (bank_run),/
