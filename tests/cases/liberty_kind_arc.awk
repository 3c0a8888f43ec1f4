# a copy of a timing model whose setup arc at s_pix_tvalid asks 30 ps less than the block needs
/pin\("/ { port = ($0 ~ /pin\("s_pix_tvalid"\)/); setup = 0 }
/timing\(\)/ { setup = 0 }
port && /timing_type : setup_rising;/ { setup = 1 }
setup && /values\(|^ *"/ {
    count = split($0, parts, "\"")
    line = parts[1]
    for (i = 2; i <= count; i++) {
        if (i % 2 == 0) {
            total = split(parts[i], values, ",")
            text = ""
            for (j = 1; j <= total; j++) text = text (j > 1 ? "," : "") sprintf("%.5f", values[j] - 0.030)
            parts[i] = text
        }
        line = line "\"" parts[i]
    }
    print line
    next
}
{ print }
