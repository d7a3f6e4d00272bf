#include "text_file.hh"

#include <zlib.h>

namespace tympanum {

std::string readTextFile(const std::string &path)
{
  gzFile file = gzopen(path.c_str(), "rb");
  if (!file)
    throw InputError("cannot open " + path);
  gzbuffer(file, 1 << 18);

  std::string text;
  size_t size = 0;
  text.resize(1 << 20);
  for (;;) {
    if (size == text.size())
      text.resize(text.size() * 2);
    int count = gzread(file, &text[size], static_cast<unsigned>(text.size() - size));
    if (count < 0) {
      int code = 0;
      std::string message = gzerror(file, &code);
      gzclose(file);
      throw InputError("cannot read " + path + ": " + message);
    }
    if (count == 0)
      break;
    size += static_cast<size_t>(count);
  }
  gzclose(file);
  text.resize(size);
  return text;
}

}  // namespace tympanum
