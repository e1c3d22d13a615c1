# ============================================================================
# bad_eco_spare_list.awk : ECO spare list copy with one entry wrong
# ============================================================================

# Run as awk -v kind=pin|name -v note=FILE -f bad_eco_spare_list.awk LIST.
# kind pin puts the first pin of the first listed gate on the net of its
# second pin, kind name gives the first listed gate a spare name that no
# cell has. The copy goes to standard output, and "spare pin was now" or
# "spare new_name" to the note file.
BEGIN {
    FS = OFS = "\t"
    done = 0
}

!done && $0 !~ /^#/ && NF == 4 && $2 !~ /^SDF/ {
    split($4, pins, " ")
    if (kind == "pin" && pins[1] ~ /=/ && pins[2] ~ /=/) {
        pin = substr(pins[1], 1, index(pins[1], "=") - 1)
        was = substr(pins[1], index(pins[1], "=") + 1)
        now = substr(pins[2], index(pins[2], "=") + 1)
        if (was != now) {
            $4 = pin "=" now substr($4, length(pins[1]) + 1)
            print $1, pin, was, now > note
            done = 1
        }
    } else if (kind == "name") {
        renamed = "spare_99_" substr($1, 10)
        print $1, renamed > note
        $1 = renamed
        done = 1
    }
}

{ print }

END {
    if (!done) {
        print "bad_eco_spare_list: no gate to change for kind '" kind "'" > "/dev/stderr"
        exit 1
    }
}
