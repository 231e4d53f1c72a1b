# Next states of the overflow interrupt's registers, given by hand so that a
# late overflow passes one gate to irq and two to INT_STATUS bit 2. The late
# events are taken from the flags' next states at their D pins, which already
# reach the register slave in time, and not from the histogram.
#
#   from NAME CELL/PIN          a net of the start layout, by a pin it reaches
#   register NAME REGISTER      output (QN) of a new register
#   gate MASTER NAME PIN=NAME   a gate; its one output drives NAME
#   next REGISTER NAME          the register's next state

# start layout
from reset_n        reset$_DFF_P_/QN
from flag0_next     u_axi_regs.overflow\[0\]$_DFF_P_/D
from flag1_next     u_axi_regs.overflow\[1\]$_DFF_P_/D
from flag0_free     spare_track0_north_0_8/A
from flag1_free     spare_track0_north_4_4/A
from enable_write   _40885_/A2
from enable_hold    _40885_/B2
from data2          _40319_/Y
from status_write   _64937_/A2
from irq_old        u_axi_regs.irq$_DFF_P_/D

# new registers
register enable_n   u_axi_regs.int_enable\[2\]$_DFF_P_
register status_n   u_axi_regs.int_status\[2\]$_DFF_P_

# INT_ENABLE bit 2
gate INVx1   enable_q        A=enable_n
gate OR2x2   enable_kept     A=enable_hold B=enable_q
gate OA211x2 enable_next     A1=enable_write A2=data2 B=enable_kept C=reset_n
next u_axi_regs.int_enable\[2\]$_DFF_P_ enable_next

# INT_STATUS bit 2: kept unless cleared, set by a rise of either flag
gate AOI21x1 status_kept     A1=data2 A2=status_write B=status_n
gate AND2x2  status_hold     A=status_kept B=reset_n
gate AND2x2  rise0           A=flag0_next B=flag0_free
gate AND2x2  rise1           A=flag1_next B=flag1_free
gate OR3x1   status_next     A=rise0 B=rise1 C=status_hold
next u_axi_regs.int_status\[2\]$_DFF_P_ status_next

# irq, with bit 2's terms beside the old next state
gate AND2x2  raise0          A=flag0_free B=enable_next
gate AND2x2  raise1          A=flag1_free B=enable_next
gate AND2x2  raise_held      A=status_hold B=enable_next
gate OR2x2   irq_early       A=irq_old B=raise_held
gate AO221x1 irq_next        A1=flag0_next A2=raise0 B1=flag1_next B2=raise1 C=irq_early
next u_axi_regs.irq$_DFF_P_ irq_next

# read data bit 2: INT_ENABLE and INT_STATUS bit 2 join the read multiplexer
# with the word selects of bits 1:0, behind the same register read gating
from enable_unselected_a  _39989_/B2
from enable_unselected_b  _39989_/B3
from status_unselected    _39989_/C2
from register_read_n      _40181_/B
from read2_old            u_axi_regs.axi_rdata\[2\]$_DFF_P_/D
gate OA332x1 read2_none   A1=enable_n A2=enable_unselected_a A3=enable_unselected_b B1=status_n B2=status_unselected B3=status_unselected C1=status_n C2=status_unselected
gate NOR2x1  read2_new    A=read2_none B=register_read_n
gate OR2x2   read2_next   A=read2_old B=read2_new
next u_axi_regs.axi_rdata\[2\]$_DFF_P_ read2_next
