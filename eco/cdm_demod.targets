# Registers whose next state eco/rtl.patch changes in the partition, and nets whose function it changes
register u_fifo.armed
register u_fifo.mark_seen
register u_fifo.overflow
