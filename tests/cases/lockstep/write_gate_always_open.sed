s/\.enable      (write_enable & bank_run),/.enable      (bank_run),/
