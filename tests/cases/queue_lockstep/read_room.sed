# Queue that holds a read back while two words are held and one is taken
# Every word keeps its value and order, and only its cycle moves.
s/((held_words == 2'd2) & queue_take)/((held_words == 2'd2) \& 1'b0)/
