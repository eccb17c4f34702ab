# Clusters of placed items, for the clock tree's leaves and the ECO's buffers

# k-means over {x y item} points, seeded evenly along x; returns the non-empty clusters
proc clusters {points count} {
    set points [lsort -integer -index 0 $points]
    set centers {}
    for {set index 0} {$index < $count} {incr index} {
        set point [lindex $points [expr {int(($index + 0.5) * [llength $points] / $count)}]]
        lappend centers [lrange $point 0 1]
    }
    for {set round 0} {$round < 10} {incr round} {
        set members [lrepeat $count {}]
        foreach point $points {
            lassign $point x y
            set best 0
            set nearest 1e30
            set index 0
            foreach center $centers {
                lassign $center cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set best $index
                }
                incr index
            }
            lset members $best [concat [lindex $members $best] [list $point]]
        }
        set centers {}
        foreach group $members {
            if {![llength $group]} { lappend centers {1e12 1e12}; continue }
            set sum_x 0
            set sum_y 0
            foreach point $group {
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
            }
            lappend centers [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        }
    }
    set found {}
    foreach group $members center $centers {
        if {[llength $group]} { lappend found [list $center [lmap point $group {lindex $point 2}]] }
    }
    return $found
}

# k-means leaves some clusters two or three times the mean size, so any cluster over the limit
# is split again, and one that k-means cannot split is cut by x.
proc bounded_clusters {points count limit} {
    set found {}
    foreach cluster [clusters $points $count] {
        lassign $cluster center members
        if {[llength $members] <= $limit} {
            lappend found $cluster
            continue
        }
        set inside [lmap point $points {expr {[lindex $point 2] in $members ? $point : [continue]}}]
        set parts [expr {int(ceil([llength $members] / double($limit)))}]
        set split [clusters $inside $parts]
        if {[llength $split] > 1} {
            lappend found {*}[bounded_clusters $inside $parts $limit]
            continue
        }
        set inside [lsort -integer -index 0 $inside]
        for {set first 0} {$first < [llength $inside]} {incr first $limit} {
            set part [lrange $inside $first [expr {$first + $limit - 1}]]
            lappend found [lindex [clusters $part 1] 0]
        }
    }
    return $found
}

# Half perimeter of the box around {x y ...} points, in microns
proc span_of {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Clusters of at most `limit` items, each within `span` microns of box half perimeter: the
# count grows from the size bound until both hold
proc spanned_clusters {points limit span} {
    set count [expr {int(ceil([llength $points] / double($limit)))}]
    while 1 {
        set found [bounded_clusters $points $count $limit]
        set widest 0.0
        foreach cluster $found {
            set members [lindex $cluster 1]
            set inside [lmap point $points {expr {[lindex $point 2] in $members ? $point : [continue]}}]
            set widest [expr {max($widest, [span_of $inside])}]
        }
        if {$widest <= $span || $count >= [llength $points]} {
            return $found
        }
        incr count
    }
}
