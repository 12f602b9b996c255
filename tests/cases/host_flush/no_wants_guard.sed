# Receiver that reads on while the host side wants a flush
s/assign fifo_empty = flushing | wants_synced | (write_pointer_core == read_pointer);/assign fifo_empty = flushing | (write_pointer_core == read_pointer);/
s/assign read_issue = ~read_hold & ~wants_synced & /assign read_issue = ~read_hold \& /
