# PIN ORDER
# The order comes from the "Pin order" table of doc/interface.rst (columns edge, order, port), a list table or
# a simple or grid table. A port cell names a port, a bus (all its bits from bit 0 upward), one bit, or a range
# such as in_data[0:511] or "in_data[0] to in_data[511]".

proc expand_ports {text} {
  set text [string trim [string map {` ""} $text]]
  if {[regexp {^(\w+)\[(\d+)\]\s+to\s+(\w+)\[(\d+)\]$} $text -> name first other last] ||
      [regexp {^(\w+)\[(\d+)\s*(?::|\.\.)\s*(\d+)\]$} $text -> name first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    set ports {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend ports "$name\[$bit\]"
    }
    return $ports
  }
  if {[[ord::get_db_block] findBTerm $text] ne "NULL"} {
    return [list $text]
  }
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^[string map {[ \\[ ] \\]} $text]\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      lappend bits $bit
    }
  }
  if {![llength $bits]} {
    error "the pin order names $text, which is no port of the design"
  }
  lmap bit [lsort -integer $bits] {string cat $text "\[$bit\]"}
}

# Rows of the first table in the lines, as lists of cell texts, header first.
proc rst_table_rows {lines} {
  set rows {}
  set first [lsearch -regexp $lines {^\s*(\.\. list-table::|\+[-=+]+\+\s*$|=+(\s+=+)+\s*$)}]
  set head [string trim [lindex $lines $first]]
  if {[string match ".. list-table::*" $head]} {
    foreach line [lrange $lines $first+1 end] {
      if {[regexp {^\s*\*\s+-\s*(.*)$} $line -> cell]} {
        lappend rows [list [string trim $cell]]
      } elseif {[regexp {^\s+-\s*(.*)$} $line -> cell] && [llength $rows]} {
        lset rows end [concat [lindex $rows end] [list [string trim $cell]]]
      } elseif {[regexp {^\S} $line]} {
        break
      }
    }
    return $rows
  }
  if {[string index $head 0] eq "+"} {
    foreach line [lrange $lines $first end] {
      set line [string trim $line]
      if {$line eq ""} {
        break
      }
      if {[string index $line 0] eq "|"} {
        lappend rows [lmap cell [lrange [split $line |] 1 end-1] {string trim $cell}]
      }
    }
    return $rows
  }
  set spans [regexp -all -indices -inline {=+} [lindex $lines $first]]
  foreach line [lrange $lines $first+1 end] {
    if {[string trim $line] eq ""} {
      break
    }
    if {[regexp {^\s*=[= ]*$} $line]} {
      continue
    }
    set cells {}
    foreach span $spans {
      lassign $span from to
      if {$span eq [lindex $spans end]} {
        set to end
      }
      lappend cells [string trim [string range $line $from $to]]
    }
    lappend rows $cells
  }
  return $rows
}

proc read_pin_order {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set start [lsearch -regexp $lines {^\s*Pin order\s*$}]
  if {$start < 0} {
    error "$file has no section \"Pin order\""
  }
  set rows [rst_table_rows [lrange $lines $start+2 end]]
  set header [lmap cell [lindex $rows 0] {string tolower $cell}]
  set columns [lmap name {edge order port} {lsearch -exact $header $name}]
  if {-1 in $columns} {
    error "the pin order table of $file needs the columns edge, order and port"
  }
  set order {}
  foreach row [lrange $rows 1 end] {
    lassign [lmap column $columns {lindex $row $column}] edge rank ports
    dict lappend order [string tolower $edge] [list $rank [expand_ports $ports]]
  }
  dict map {edge entries} $order {
    concat {*}[lmap entry [lsort -real -index 0 $entries] {lindex $entry 1}]
  }
}
