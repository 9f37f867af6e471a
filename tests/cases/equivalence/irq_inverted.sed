# The output buffer of irq becomes an inverter.
/^ BUF[^ ]* [^ ]* (\.A([^)]*),$/{
N
s/^ BUF[^ ]* \([^\n]*\n *\.Y(irq));\)$/ INVx1_ASAP7_75t_R \1/
}
