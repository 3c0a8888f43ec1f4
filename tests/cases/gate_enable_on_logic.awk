# the first clock gate that synthesis inferred, with its test enable on its own enable's net
!done && /sg13g2_slgcp_1 .*clockgate\$/ { inside = 1 }
inside && match($0, /\.GATE\([^)]*\)/) { enable = substr($0, RSTART + 6, RLENGTH - 7) }
inside && /\.SCE\(/ && enable != "" {
    sub(/\.SCE\([^)]*\)/, ".SCE(" enable ")")
    inside = 0
    done = 1
}
{ print }
END { if (!done) exit 1 }
