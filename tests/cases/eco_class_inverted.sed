# Make the ECO's new class bit the complement of what it must be, by an OAI21 in place of its OA21
s/^\( *\)OA21x2_ASAP7_75t_L eco_class_now (/\1OAI21x1_ASAP7_75t_L eco_class_now (/
