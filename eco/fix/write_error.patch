# Release 1.3: a refused fault record leaves FQ_PROD, and irq follows WRITE_ERROR.
# Made on the top after the kit update, with the spare cluster spare_c017 beside
# the fault-queue writer. Nets are named as in that layout.

spare spare_c017_nor2 spare_c017_mux2 spare_c017_inv0 spare_c017_a21oi
net fix_bresp_okay fix_prod_advance fix_irq_pending_n fix_irq_quiet_n

# FQ_PROD advances on an OKAY response only
# bresp_okay = !(bresp[1] | bresp[0]), from the buffered w_axi_bresp inputs
connect spare_c017_nor2/A net6569
connect spare_c017_nor2/B net6570
connect spare_c017_nor2/Y fix_bresp_okay

# prod_advance = B handshake in WAIT_B and bresp_okay; _05674_ is the inverted
# handshake (nand of the buffered w_axi_bvalid and phase[1]), A1 stays on the tie
connect spare_c017_mux2/S _05674_
connect spare_c017_mux2/A0 fix_bresp_okay
connect spare_c017_mux2/A1 spare_c017_lo0
connect spare_c017_mux2/X fix_prod_advance

# the enable of the eight fq_prod registers: the inverter chain in front of
# bits 0 to 6 and the next-state gate of bit 7 take prod_advance in the place
# of the handshake, which still steers phase[0] through _14190_
connect rebuffer10986/A fix_prod_advance
connect _13402_/A2 fix_prod_advance

# irq also follows WRITE_ERROR
# _07682_ is low while the ring holds a record or OVERFLOW is set, and the irq
# register's next state is IRQ_EN and not _07682_ (_14465_)
connect spare_c017_inv0/A _07682_
connect spare_c017_inv0/Y fix_irq_pending_n

# irq_quiet_n = !(write_error | !_07682_): low once WRITE_ERROR is set, with A1
# and A2 both on write_error
connect spare_c017_a21oi/A1 u_fault_writer.write_error
connect spare_c017_a21oi/A2 u_fault_writer.write_error
connect spare_c017_a21oi/B1 fix_irq_pending_n
connect spare_c017_a21oi/Y fix_irq_quiet_n
connect _14465_/A fix_irq_quiet_n
