# Queue that offers the word of the other bank of its half
s/capture_bank = {capture_segment\[0\], capture_part}/capture_bank = {capture_segment[0], ~capture_part}/
