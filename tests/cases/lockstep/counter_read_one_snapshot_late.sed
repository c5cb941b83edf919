s/default: read_value = conflict_next\[address\[1:0\]\];/default: read_value = conflict_pair[address[1:0]];/
