Top routing at the register files
=================================

The first detailed route left 491 violations, all within 0.2 um of the west edge of the
four register files, where their 210 signal pins sit as 24 nm squares on M4. With the
macros at x 313.092 um, the M5 tracks missed the pin centres, and the router reached each
pin with an M4 stub that ran east into the macro's own obstruction.

Placing the macros so that an M5 track lies over each pin made it worse (1,410
violations), because the via's M4 enclosure then comes within spacing of the macro's M4
supply straps, which start 24 nm east of the pins. The partition, whose register files
route clean, has the track 8 nm east of the pin centre. The top now places the column so
that the track is 6 nm east of the pin centre, the nearest such point on the site grid,
and the route closes.

=========================  ===========  ===========  ===========
Register file x (um)       313.092      312.768      312.714
=========================  ===========  ===========  ===========
M5 track to pin centre     +12 nm       0            +6 nm
Router violations          491          1,410        0
=========================  ===========  ===========  ===========

Global routing still ends with 18 gcell edges over capacity by one or two tracks, all in
the horizontal channel where the two rows of partition pins meet the buses to the
strips. A density limit of 40% on the channel stopped the detailed placement, because the
tap and end cells lie under it, and was taken out again. The router's log lines for these
runs stand with the tools, in ``tools/logs/``.
