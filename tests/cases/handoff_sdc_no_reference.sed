# Every port delay loses its reference register and counts from the clock port instead.
s/ -reference_pin \[get_pins {[^}]*}\]//
