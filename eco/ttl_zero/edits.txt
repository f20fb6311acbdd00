# ============================================================================
# edits.txt
# Spare-cell edits of release 1.4 on release 1.3
# ============================================================================
#
# net NAME               a new net
# connect CELL PIN NET   the pin leaves its net and joins NET
#
# The OR4 output _07829_ is high unless an ENCAP-like opcode meets TTL bits
# [5:1] at 0. Its loads move to _07829_ OR NOT source TTL bit 0, built in
# cluster 10 (the Catamaran-ENC specification, section 17).

# Inverted TTL bit 0 of the descriptor source: skid head or input port
net     ttl_bit0_n
connect spare_c010_mux  A1 _07647_
connect spare_c010_mux  A2 _00440_
connect spare_c010_mux  B1 net4982
connect spare_c010_mux  B2 _08042_
connect spare_c010_mux  Y  ttl_bit0_n

# TTL of exactly 1 on an ENCAP-like opcode, and its complement
net     ttl_expired
net     ttl_expired_n
connect spare_c010_nor  A  _07829_
connect spare_c010_nor  B  ttl_bit0_n
connect spare_c010_nor  Y  ttl_expired
connect spare_c010_invb A  ttl_expired
connect spare_c010_invb Y  ttl_expired_n

# Former loads of _07829_
connect _25268_         B2 ttl_expired_n
connect _25273_         A1 ttl_expired_n
connect _25274_         A  ttl_expired_n
connect _25279_         A  ttl_expired_n
connect _25299_         A  ttl_expired_n
connect remap5235       A  ttl_expired_n
connect remap5264       A  ttl_expired_n
