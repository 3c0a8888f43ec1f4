# the first spare gate input met on a net other than a tie, taken off that net and named on stderr
/^NETS / { nets = 1 }
/^END NETS/ { nets = 0 }
nets && $1 == "-" { tie = $2 ~ /^spare_[0-9][0-9]_tie(lo|hi)_[0-9]+_L_(LO|HI)$/ }
nets && !tie && !done {
    rest = $0
    while (!done && match(rest, /\( spare_[0-9][0-9]_[a-z0-9_]+ [A-D][0-9]? \)/)) {
        split(substr(rest, RSTART, RLENGTH), words, " ")
        if (words[2] !~ /^spare_[0-9][0-9]_(tielo|tiehi|antennanp|s?df[a-z]*_[0-9]+)_[0-9]+$/) {
            start = length($0) - length(rest) + RSTART
            $0 = substr($0, 1, start - 1) substr($0, start + RLENGTH + 1)
            print words[2] " input " words[3] > "/dev/stderr"
            done = 1
        }
        rest = substr(rest, RSTART + RLENGTH)
    }
}
{ print }
END { if (!done) exit 1 }
