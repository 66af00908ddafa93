# each full adder of the galois unit's multiplier becomes a module of its
# own, so abc maps one adder at a time. rebalanced as a whole, the top product
# bit is beyond the conflict limit of the sign-off equivalence proof.
select -assert-count 1 {galois_unit*/t:$mul}
alumacc {galois_unit*/t:$mul}
maccmap {galois_unit*/t:$macc*}

# partial products to gates, so that their constant bits reach the adders
techmap {galois_unit*/t:$fa} %ci2 {galois_unit*/t:$and} %i
opt_expr {galois_unit*}

techmap -map [file dirname [info script]]/product_adder_map.v {galois_unit*/t:$fa}
wrapcell -name product_adder {galois_unit*/t:$fa}
yosys rename -enumerate -pattern product_adder_% {galois_unit*/t:product_adder}
