# Registers whose next state eco/rtl.patch changes at the top, and nets whose function it changes.
register u_deskew_reader.words_ok

# The read-issue term: the first read after alignment skips the words check, so the one place
# where words_ok enters the read logic takes words_ok || first_read instead, with
# first_read = !ovf_armed && (returning == 0). Synthesis and the flow's repair gave the read
# addresses, the read pointers and the output buffer's reservations copies of the issue term of
# their own, all fed from words_ok's output: moving its loads patches every copy at once, where
# driving the net issue from its patched cone left those copies on the old term.
# gate NAME MASTER PIN=NET ...: a new cell; NET is a register's RTL name (its Q output) or a new net
# loads REGISTER NET: every functional load of the register's Q output moves to the new net
gate first_read_a sg13g2_nor3_1 A=u_deskew_reader.ovf_armed B=u_deskew_reader.returning[1] C=u_deskew_reader.returning[2] Y=first_read_a
gate first_read_b sg13g2_nor3_1 A=u_deskew_reader.returning[3] B=u_deskew_reader.returning[4] C=u_deskew_reader.returning[5] Y=first_read_b
gate words_ok_or_first sg13g2_a21o_1 A1=first_read_a A2=first_read_b B1=u_deskew_reader.words_ok X=words_ok_or_first
loads u_deskew_reader.words_ok words_ok_or_first
