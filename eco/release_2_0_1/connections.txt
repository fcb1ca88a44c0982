_037013_ u_sequencer.u_revision.rev_bit\[4\].u_high H
_037013_ _098122_ B2
_037013_ _098122_ B3
_029702_ u_sequencer.u_revision.rev_bit\[4\].u_low L
