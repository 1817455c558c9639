# run headless with QT_QPA_PLATFORM=offscreen; save_image renders without
# a window, and the gui:: commands are not available there.
read_db $::env(IMAGE_ODB)
set stem $::env(IMAGE_STEM)
set width 1400

save_image -width $width \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  ${stem}_floorplan.png

save_image -width $width \
  -display_option {Nets/* false} -display_option {Instances/Physical/* false} \
  ${stem}_cells.png

foreach map {"Placement Density" "Estimated Congestion (RUDY)"} {
  set name [string tolower [regsub -all {[^A-Za-z]+} $map _]]
  save_image -width $width \
    -display_option {Nets/* false} -display_option {Instances/StdCells/* false} \
    -display_option [list "Heat Maps/$map" true] \
    ${stem}_[string trim $name _].png
}
