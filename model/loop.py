"""Code and carrier loop filters with a held NCO command."""

import numpy

MASK32 = 0xFFFFFFFF

CODE_PROPORTIONAL_SHIFT = 4
CODE_INTEGRAL_SHIFT = 7
CARRIER_PROPORTIONAL_SHIFT = 16
CARRIER_INTEGRAL_SHIFT = 19

# gain word that moves the replica by the whole error in one held epoch
CODE_UNIT_GAIN = 26214.4
CARRIER_UNIT_GAIN = 66760.0


def update(integrator, error, gain, proportional_shift, integral_shift):
    """Integrator and new command, both 32-bit words."""
    product = error * gain
    integrator = (integrator + (product >> integral_shift)) & MASK32
    command = (integrator + (product >> proportional_shift)) & MASK32
    return integrator, command


def loop_gains(gain, unit_gain, proportional_shift, integral_shift):
    kp = gain / unit_gain
    ki = kp / (1 << (integral_shift - proportional_shift))
    return kp, ki


def poles(kp, ki):
    """Closed-loop poles of the loop with one epoch of command delay.

    A command computed from the dump of epoch m is written during epoch m+1,
    taken by the channel at the end of epoch m+1 and held through epoch m+2.
    With x the replica position at an epoch start, f the frequency held over
    an epoch (both in discriminator units per epoch), v the integrator and e
    the discriminator averaged over the epoch:

        x[m+1] = x[m] + f[m]
        e[m]   = s - x[m] - f[m] / 2
        v[m]   = v[m-1] + Ki e[m]
        f[m+2] = v[m] + Kp e[m]

    so 2 z^2 (z - 1)^2 + ((Kp + Ki) z - Kp)(z + 1) = 0. The thesis "Spread
    spectrum signal tracking loop models and raw measurements accuracy
    improvement method", Chapter III.2, gives the multi-rate structure; the
    equations are derived here.
    """
    polynomial = numpy.polyadd(2.0 * numpy.polymul([1, 0, 0], [1, -2, 1]),
                               numpy.polymul([kp + ki, -kp], [1, 1]))
    return numpy.roots(polynomial)


def stable_limit(unit_gain, proportional_shift, integral_shift, step=16):
    """Largest gain word (multiple of step) with every pole inside the circle."""
    best = 0
    for gain in range(step, 65536, step):
        kp, ki = loop_gains(gain, unit_gain, proportional_shift, integral_shift)
        if max(abs(poles(kp, ki))) < 1.0:
            best = gain
        else:
            break
    return best


def step_response(gain, unit_gain, proportional_shift, integral_shift, epochs=40):
    """Discriminator after a unit step of s, in the linear model."""
    kp, ki = loop_gains(gain, unit_gain, proportional_shift, integral_shift)
    x = 0.0
    v = 0.0
    held = [0.0, 0.0]
    errors = []
    for _ in range(epochs):
        f = held.pop(0)
        e = 1.0 - x - f / 2.0
        v += ki * e
        held.append(v + kp * e)
        x += f
        errors.append(e)
    return errors


if __name__ == "__main__":
    for name, unit, ps, ls in (("code", CODE_UNIT_GAIN, CODE_PROPORTIONAL_SHIFT,
                                CODE_INTEGRAL_SHIFT),
                               ("carrier", CARRIER_UNIT_GAIN,
                                CARRIER_PROPORTIONAL_SHIFT,
                                CARRIER_INTEGRAL_SHIFT)):
        limit = stable_limit(unit, ps, ls)
        print(name, "stable up to gain", limit)
        for gain in (2048, 4096, 8192, 16384):
            kp, ki = loop_gains(gain, unit, ps, ls)
            radius = max(abs(poles(kp, ki)))
            print("  gain", gain, "Kp %.4f Ki %.5f pole radius %.4f" % (kp, ki, radius))
