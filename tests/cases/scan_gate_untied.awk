# the first clock gate that synthesis inferred, with its test enable tied low in place of scan_en
!done && /sg13g2_slgcp_1 .*clockgate\$/ { inside = 1 }
inside && /\.SCE\(/ {
    sub(/\.SCE\([^)]*\)/, ".SCE(1'b0)")
    inside = 0
    done = 1
}
{ print }
END { if (!done) exit 1 }
