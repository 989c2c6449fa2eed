# one sample pin renamed, as a hand edit of the LEF would
s/^  PIN smp_h_i\[3\]$/  PIN smp_h_i_3/
s/^  END smp_h_i\[3\]$/  END smp_h_i_3/
