# Queue whose bank reads run ahead from the read of word 2, not word 1
s/assign ahead_read = read_fire & ~read_last & (read_index != '0);/assign ahead_read = read_fire \& ~read_last \& (read_index > 1);/
