# Registers whose next state eco/rtl.patch changes at the top, and nets whose function it changes.
# The read-issue term reaches the read addresses, the read pointers and the output buffer's
# reservations through logic of their own as well as through the net issue.
register u_deskew_reader.words_ok
net issue
register u_deskew_reader.rd_addr*
register u_deskew_reader.rd_ptr*
register u_out_buffer.reserved*
