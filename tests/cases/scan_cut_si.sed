# Cut the SI of the second flop of chain 1 in the small partition and tie it low
s/\.SI(q_1a_n)/.SI(low)/
