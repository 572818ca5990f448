import ivr_ref

# Bad input for the register check: a model that sets COMMAND_ERROR in every revision, as one
# would that left out the revision when the bit was added.


class Registers(ivr_ref.Registers):

    def accept(self, tile):
        super().accept(tile)
        if ivr_ref.command_error_causes(tile, *self.picture_size()):
            self.command_error = True
