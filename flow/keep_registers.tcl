# One flop per RTL register bit
# Yosys merges flops with the same inputs and keeps one name (the job's set and line bits, the
# three networks' egress header bits). The rtl check then finds the others without a partner and
# cannot prove what reads them, since flops without reset may start apart. The keep also holds
# about 120 flops that nothing reads (ingress dest bits, e3_q), some 40 um2.
setattr -set keep 1 t:\$*dff*
