# the block's SPEF without the net of port m_prof_tvalid
/^\*D_NET / { held = $0; holding = 1; cut = 0; next }
holding && /^\*P m_prof_tvalid / { cut = 1 }
holding { held = held "\n" $0 }
holding && /^\*END/ { if (!cut) print held; holding = 0; next }
!holding { print }
