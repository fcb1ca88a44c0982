# the synthesis script as it stands, then the choice report beside its other reports
source tools/synth.tcl
report_choices > $out/choices.txt
