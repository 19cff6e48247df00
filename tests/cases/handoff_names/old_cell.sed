s/^\( *cell *( *"\{0,1\}\)lookup_bank_[A-Za-z0-9]*\("\{0,1\} *)\)/\1lookup_bank\2/
