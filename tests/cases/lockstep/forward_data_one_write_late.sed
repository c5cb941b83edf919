s/source_bits\[bit_index\]\[2 \* BANKS + w\] = w4_data\[w\]\[bit_index\];/source_bits[bit_index][2 * BANKS + w] = w5_data[w][bit_index];/
