# s_axil_rdata[1] of release 1.6 with the inputs of its read data mux swapped: word 6 then reads the
# old term and every other word a 1
/^ sg13g2_mux2_1 spare_03_mux2_1_1 / { inside = 1; found = 1 }
inside && /\.A0\(/ { sub(/\.A0\(/, ".A1(") ; print; next }
inside && /\.A1\(/ { sub(/\.A1\(/, ".A0(") }
inside && /\);$/ { inside = 0 }
{ print }
END { if (!found) { print "no spare_03_mux2_1_1" > "/dev/stderr"; exit 1 } }
